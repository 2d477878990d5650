#!/usr/bin/env bash
# The design tools that the flow and the checks call; a missing one fails the caller.
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout; do
  command -v "$tool" > /dev/null || { echo "$tool is not installed"; exit 1; }
done
