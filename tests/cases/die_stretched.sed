# the die a third lower, so that its ratio leaves the outline's
/^DIEAREA /s/( 0 0 ) ( \([0-9]*\) \([0-9]*\) )/( 0 0 ) ( \1 72720 )/
