# a violation row whose time the check cannot read
2s/^[0-9]*\t/about 1 ns\t/
