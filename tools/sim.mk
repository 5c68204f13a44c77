#===============================================================================
# sim.mk  Simulator commands of the simulation checks
#===============================================================================
SIM_THREADS ?= 2

SIMULATE       := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                  --timescale 1ns/1ps --seed 1
SIMULATE_GATES := $(SIMULATE) -nospecify
