# Spare-cell plan of ratid (doc/layout.rst, Spare cells)
# Read by flow/spares.tcl, which builds the clusters, and by scripts/check_floorplan.tcl and
# scripts/spare_map.tcl, which hold the layout to them.

# The flow sources hooks inside a procedure, so the plan is global.
global spare_prefix spare_flavour spare_distance spare_min_row spare_spread spare_mix spare_regions
set spare_prefix spare_
set spare_flavour L

# Farthest point of the standard-cell rows from a cluster's centre
# Row pieces shorter than spare_min_row (um) hold only fill and are not counted.
set spare_distance 16.0
set spare_min_row 5.0
# Farthest a cluster's cell may lie from the cluster's centre once legalized
set spare_spread 8.0

# Cluster mixes: master (without the flavour suffix) and count
# TIELOx1 is counted once more than listed: one tie holds every spare input of the cluster.
set spare_mix(logic) {
  INVx2 2  BUFx2 1  NAND2x1 2  NOR2x1 2  AOI21x1 1  OAI21x1 1  AOI22x1 1  OAI22x1 1
  AO22x1 1  XOR2x1 1  XNOR2x1 1  MAJx2 1  TIEHIx1 1  TIELOx1 1  SDFHx1 2
}
set spare_mix(datapath) {
  INVx2 3  BUFx2 1  NAND2x1 3  NOR2x1 3  AOI21x1 1  OAI21x1 1  AOI22x1 2  OAI22x1 1
  AO22x1 4  XOR2x1 2  XNOR2x1 2  MAJx2 2  FAx1 1  TIEHIx1 1  TIELOx1 1  SDFHx1 4
}

set spare_mix(ring) {
  INVx2 2  NAND2x1 4  NOR2x1 4  AOI21x1 1  OAI21x1 1  AO22x1 2  TIEHIx1 1  TIELOx1 1  SDFHx1 2
}
set spare_mix(fill) {
  INVx2 2  NAND2x1 2  NOR2x1 2  AOI22x1 1  OAI22x1 1  XOR2x1 1  TIEHIx1 1  SDFHx1 1
}

# Regions where fixes are likeliest: name, mix, register patterns, and for a region of pins in place
# of registers, the pin patterns and the registers whose clock its flops take
# Every register (or pin) of a region lies within reach of one of the region's own clusters.
set spare_regions {
  {scorer15 datapath {u_prefix.u_scorer15.*}}
  {scorer30 datapath {u_prefix.u_scorer30.*}}
  {decision datapath {u_decision.* u_result_queue.*}}
  {ring ring {u_ring.*}}
  {config logic {u_config_copy.* u_context.*}}
  {ingest logic {u_capture.u_ingest.*}}
  {fifo logic {u_capture.u_fifo.*}}
}

# Cluster name from a spare cell's name
proc spare_cluster_of {name} {
  if {[regexp "^${::spare_prefix}(\[a-z0-9\]+)_" $name -> cluster]} { return $cluster }
  return ""
}

# Mix of a cluster
proc spare_kind_of {cluster} {
  foreach region $::spare_regions {
    if {[regexp "^[lindex $region 0]n\\d+$" $cluster]} { return [lindex $region 1] }
  }
  if {[regexp {^fill\d+$} $cluster]} { return fill }
  return ""
}
