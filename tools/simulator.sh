# Shell functions that run the team's event simulator (Poppy, four-state).
# Sourced by the unit benches' run scripts.

# SIMULATE
# simulate FILE_LIST TOP SEED [PLUSARGS...]: compile and run at once, exit status 1 on $error or a failed assertion
simulate() {
    list=$1
    top=$2
    seed=$3
    shift 3
    poppy sim -f "$list" --top "$top" --seed "$seed" "$@"
}

# SIMULATE_RANDOM_START
# simulate_random_start FILE_LIST TOP SEED MODULE [PLUSARGS...]: the same, with MODULE's state from random two-state values
simulate_random_start() {
    list=$1
    top=$2
    seed=$3
    module=$4
    shift 4
    poppy sim -f "$list" --top "$top" --seed "$seed" --two-state=random:"$seed" --two-state-module "$module" "$@"
}
