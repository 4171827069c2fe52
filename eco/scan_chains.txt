# Planned length of each of the top's own scan chains after the release 1.2 ECO: release 1.1's lengths, with the
# eight new flops in the chain of scan_in[53]
48 91
49 156
50 156
51 156
52 157
53 164
54 156
55 157
