# Simulator command of the checks. flow/checks.mk names only this variable.

SIM_THREADS ?= 2

# The scripts fill in {files}, {top}, {plusargs} and {work}. Cell models run without their specify blocks, so the
# netlist simulates with zero delay from an unknown state, and the seed fixes the bench's random stimulus.
SIMULATE = poppy sim -nospecify --threads $(SIM_THREADS) --seed 1 --cache {work} -f {files} --top {top} {plusargs}

# Upset injection: the first run builds the image into {work}, and every later run takes it from there. Each run
# asks for one simulation thread, since the script runs several side by side.
UPSET_SIM = poppy sim -nospecify --threads 1 --seed 1 --cache {work} -f {files} --top {top} {plusargs}
