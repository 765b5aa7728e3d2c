# ----------------------------------------------------------------------------
# session.tcl
# Effort of every laypnr session
# ----------------------------------------------------------------------------

# High effort adds setup repair rounds and places again on new logic. On
# the placement of one run, repair behind the clock tree reached -125 ps at
# SS at high effort and -241 ps at normal effort, in 5 minutes against 1.5.
set_effort high

# Repair trades area for slack more freely than by default, and
# timing-driven placement may rebuild cones of logic. The repair rounds of
# runs t0 and f1 stopped where 1% of the period was worth 1.2% and 2.3% of
# the cell area, with more free area in the core than the cells took. The
# area setting alone overflowed global routing (run f2a); with the rebuilt
# cones, run f2b met setup after detailed routing (runs/release_1_4.rst).
# Port buffers are kept in every stage: on the frozen outline, the
# detailed placement repair of run out1 rebuilt the cone behind an input
# port and took in its buffer (runs/outline.rst). The settings live in the
# design, so they are made again whenever a session loads one.
proc repair_settings {args} {
    set_opt_config -area_per_period 20 -placement_remap 1 -keep_port_buffers 1
}
trace add execution read_db leave repair_settings
trace add execution link_design leave repair_settings
