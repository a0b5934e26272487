# ECO HOOKS
# Settings of the router's repair that the restart ECO's stage needs beyond
# OpenROAD's commands. They are kept in the database, so the release's
# repair stage that follows reads them too.

# Repair may give more area for slack than its default trade. With the
# default it stopped with the new paths 1.2 ns short and room to spare.
proc eco_repair_effort {} {
  set_opt_config -area_per_period 20 -effort high
}
