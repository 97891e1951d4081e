# The simulator's command lines for the checks in scripts/checks.mk.

# a four-state run from X: $(1) file list, $(2) top, $(3) seed, $(4) more
# words from the two below; timing checks and specify paths are off, since
# the cell models carry no delays of this layout
run_check_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) -nospecify -I scripts $(4)

# plusargs from a file: $(1) file
check_sim_plusargs = -f $(1)

# the cells' state tables start from random values in place of X: $(1) seed
check_sim_random_start = -initreg random:$(1)

# how the simulator reports an error or a failed assertion in its log
CHECK_SIM_ERROR = ^ERROR:
