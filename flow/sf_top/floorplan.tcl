set geometry_dir $::env(FLOORPLAN_DIR)
exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py \
  --bank-lef $::env(BANK_LEF) \
  --tech-lef $::env(TECH_LEF) \
  --cell-lef $::env(SC_LEF) \
  --site $::env(PLACE_SITE) \
  --out $geometry_dir >@ stdout
source $geometry_dir/geometry.tcl
