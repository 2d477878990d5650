# Simulator command of the checks. flow/checks.mk names only this variable.

SIM_THREADS ?= 2

# The scripts fill in {files}, {top}, {plusargs} and {work}. Cell models run without their specify blocks, so the
# netlist simulates with zero delay from an unknown state, and the seed fixes the bench's random stimulus.
SIMULATE = poppy sim -nospecify --threads $(SIM_THREADS) --seed 1 --cache {work} -f {files} --top {top} {plusargs}
