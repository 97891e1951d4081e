# chain 3 loses its scan input: the first flop of the chain takes a constant
s/\.SI(scan_in\[3\])/.SI(1'b0)/
