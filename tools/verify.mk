# Simulator commands of the project's own checks

# Reset check: four states, and the options of a random start state of the module MODULE from seed SEED
RESET_X_SIM ?= $(SIM) sim --threads 4
RESET_X_RANDOM_START ?= --two-state=random:SEED --two-state-module MODULE
RESET_X_ENV = SIMULATOR='$(RESET_X_SIM)' RANDOM_START='$(RESET_X_RANDOM_START)'

# Power estimate: the workload run, and the options that write the activity of SCOPE to FILE from FROM_PS on
POWER_SIM ?= $(SIM) sim --threads 4
POWER_ACTIVITY ?= --activity FILE --activity-scope SCOPE --activity-from FROM_PS
POWER_ENV = SIMULATOR='$(POWER_SIM)' ACTIVITY_OPTIONS='$(POWER_ACTIVITY)'
