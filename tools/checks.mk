# Simulator and timer of the project's own checks

# Simulator; each command takes the top module, then -f LIST and plusargs
SIM_RTL = $(SIM) sim --threads 2 --seed 1 --top
SIM_GATES = $(SIM) sim --threads 2 --seed 1 -nospecify --top

# Runs an OpenROAD script to its end
TIMER = $(PNR) -no_init -no_splash -threads 2 -exit

export SIM_RTL SIM_GATES TIMER
