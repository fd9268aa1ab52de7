# Bad input for the constraint check: the clock alone, with no port budgets,
# leaves every input and output path unconstrained.
source constraints/det_tile_budgets.sdc
source constraints/det_tile_clock.sdc
