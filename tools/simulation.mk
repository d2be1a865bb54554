# SIMULATION FOR THE CHECKS
# The check scripts fill in {sources}, a file that lists the sources one a line, and {top}. The
# activity run also takes {activity}, {scope}, and {start} and {end} in the bench's time
# precision, at which the simulator stops. Cell models run without their specify blocks.
SIM_THREADS := 4
SIMULATE = $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f {sources} --top {top}
SIMULATE_ACTIVITY = $(SIMULATE) --activity {activity} --activity-scope {scope} \
  --activity-from {start} -timeout {end}
