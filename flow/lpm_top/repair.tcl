# Top repair settings

# The stock repair stage leaves the dont-use list unset
set_dont_use $::env(DONT_USE_CELLS)
