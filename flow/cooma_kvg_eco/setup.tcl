# ------------------------------------------------------------------
#  setup.tcl    queue-empty counter ECO of the 1.0 top
# ------------------------------------------------------------------

# The new logic is synthesized on its own and joined to the released
# top; every later stage runs with the top's own settings
set design     kvg_eco_queue_count
set blackboxes {}
set parameters {}
