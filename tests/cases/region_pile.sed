# every placed cell piled at one point north of the fabric band
s/+ PLACED ( -*[0-9]* -*[0-9]* )/+ PLACED ( 30024 110160 )/
