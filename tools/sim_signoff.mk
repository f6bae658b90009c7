# SIGN-OFF CHECKS
# The project's own sign-off benches run in the simulator, and flat timing in the place-and-route tool.
SIGNOFF_SIMULATE := tools/sim_run.sh
SIGNOFF_TIMER = laypnr -threads $(SIGNOFF_THREADS) -exit
