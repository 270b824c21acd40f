# testbench targets (owned by the testbench work)
