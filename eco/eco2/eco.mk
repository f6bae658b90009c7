# ECO 2 comes after release 2.0's masks, so it is made in metal alone on the spare cells.
ECO_CHANGE := metal
