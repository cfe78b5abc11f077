# Four-state simulator of the reset check. tests/xprop/run.sh fills in {list}, {top} and {seed}. The kit's
# clock gate model runs without its timing checks, which mean nothing in a zero-delay simulation.
XPROP_THREADS ?= 2
export XPROP_SIMULATOR = poppy sim --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) -nospecify \
  --timescale 1ps/1ps -f {list} --top {top} --seed {seed}
