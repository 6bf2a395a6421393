* Scan enable held high: the scan flop takes SI and never sees the data edge.
.param scan_enable=0.63
