# Spare-cell plan of ratid (doc/layout.rst, Spare cells)
# Read by flow/spares.tcl, which builds the clusters, and by scripts/check_floorplan.tcl and
# scripts/spare_map.tcl, which hold the layout to them.

# The flow sources hooks inside a procedure, so the plan is global.
global spare_prefix spare_flavour spare_distance spare_min_row spare_spread spare_mix spare_regions spare_fields
global spare_field_gates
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
  INVx2 2  NAND2x1 8  NOR2x1 8  AOI21x1 1  OAI21x1 1  AO22x1 2  TIEHIx1 1  TIELOx1 1  SDFHx1 2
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

# Ring fields: name, lowest and highest bit of u_ring.update_reg
# A new reset value of a field takes a NAND2 for each bit that goes from 0 to 1 and a NOR2 for each bit
# that goes from 1 to 0, each within reach of its own bit's register. A field of n bits therefore has
# n free NAND2 and n free NOR2 that can be paired one to one with its registers within reach.
set spare_field_gates {NAND2x1 NOR2x1}
set spare_fields {
  thr15 0 7  thr30 8 15  thr_w 16 23  thr_nb 24 31  thr_cm 32 39  thr_fc 40 47  thr_be 48 55
  w15 56 63  w30 64 71  w_wcdma 72 79  w_gsm 80 87  w_fcch 88 95  w_burst 96 103  w_nbiot 104 111
  min_score 112 121  floor_depth 122 124
}

# Bit of a ring update register, or -1
proc spare_field_bit {name} {
  if {[regexp {^u_ring\.update_reg\\?\[(\d+)\\?\]} $name -> bit]} { return $bit }
  return -1
}

# Largest pairing of registers with spare gates within reach
# registers and gates are lists of {name x y}; a gate serves one register. Returns the pairs as a
# dictionary from register to gate.
proc spare_field_pairs {registers gates reach} {
  set ::spare_pair_gate {}
  set ::spare_pair_reg {}
  set ::spare_pair_near {}
  foreach register $registers {
    lassign $register name x y
    set near {}
    foreach gate $gates {
      lassign $gate gate_name gx gy
      if {hypot($gx - $x, $gy - $y) <= $reach} { lappend near $gate_name }
    }
    dict set ::spare_pair_near $name $near
  }
  foreach register $registers {
    set ::spare_pair_seen {}
    spare_field_augment [lindex $register 0]
  }
  return $::spare_pair_reg
}

proc spare_field_augment {register} {
  foreach gate [dict get $::spare_pair_near $register] {
    if {[dict exists $::spare_pair_seen $gate]} continue
    dict set ::spare_pair_seen $gate 1
    if {![dict exists $::spare_pair_gate $gate] || [spare_field_augment [dict get $::spare_pair_gate $gate]]} {
      dict set ::spare_pair_gate $gate $register
      dict set ::spare_pair_reg $register $gate
      return 1
    }
  }
  return 0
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
