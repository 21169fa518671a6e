# Simulator and timer of the project's own checks

# Simulator; each command takes the top module, then -f LIST and plusargs
SIM_RTL = $(SIM) sim --threads 2 --seed 1 --top
SIM_GATES = $(SIM) sim --threads 2 --seed 1 -nospecify --top

# Simulator of the testbench's runs on the RTL, as the bench target runs them
SIM_BENCH = $(SIM) sim --threads 2 --seed 1 -nospecify --top

# Runs an OpenROAD script to its end
TIMER = $(PNR) -no_init -no_splash -threads 2 -exit

# Proof of this checkout's RTL against an older release, step by step
RELEASE_PROOF = tools/release_proof.sh

export SIM_RTL SIM_GATES SIM_BENCH TIMER
