# A test input of the ECO stages' self-tests, not a change to the block: one new flag register in u_config with
# its read path and a revision byte, small enough for the spares beside u_config. It is made in metal alone.
ECO_CHANGE := metal
