# Slice repair settings

# Cell area counts for little beside the macros, so repair may spend it on period
# and go on closing the ends within reach while the worst path stays missed.
set_opt_config -area_per_period 20 -close_reachable 1
