# RTL runs of the bench for the mutants of STATUS bit 11, which share one compiled design in the
# folder given after SIM_CACHE
SIM_RTL_CMD = $(POPPY) sim --seed 1 --threads 1 --build-threads 1
SIM_CACHE = --cache
