# Routing of the top
# The top's global route leaves a few hundred gcells over capacity with ten
# congestion iterations (run r07), which the detailed router has to clear.
# Each of its later passes takes long on a die of this size, so it stops
# after twenty; any violation left is reported by the stage and by
# sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 20
