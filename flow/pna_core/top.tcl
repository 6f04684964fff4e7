# ----------------------------------------------------------------------------
# top.tcl : pna_core views, geometry queries and stage loading
# ----------------------------------------------------------------------------

# -- Slice views ---------------------------------------------------------------

# One timing view a corner, named pna_slice_CORNER.lib beside the abstract.
proc read_slice_views {{corners slow}} {
  global slice_lef slice_views
  if {![file exists $slice_lef]} { fail "no slice abstract at $slice_lef" }
  if {[[ord::get_db] findMaster pna_slice] eq "NULL"} {
    read_lef $slice_lef
  }
  foreach corner $corners {
    set view $slice_views/pna_slice_$corner.lib
    if {![file exists $view]} { fail "no slice timing view at $view" }
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $view
    } else {
      read_liberty $view
    }
  }
}

proc load_top_netlist {netlist} {
  global design
  read_libraries
  read_slice_views
  read_verilog $netlist
  link_design $design
  read_constraints ""
}

proc load_top_stage {name {sdc ""} {corners slow}} {
  global stage_dir signal_layers
  read_libraries $corners
  read_db $stage_dir/$name.odb
  read_slice_views $corners
  read_constraints $sdc
  unused_inputs
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

# Behind the tree the router's timer lists an input that drives nothing as an
# unconstrained endpoint when its delay counts from a reference pin. The
# ignored address bits keep their budget, counted from the clock alone.
proc unused_inputs {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
  set ports [get_ports {apb_paddr[0] apb_paddr[1]}]
  set_input_delay -clock pclk -max 9.0 $ports
  set_input_delay -clock pclk -min 0.0 $ports
}

# -- Geometry ------------------------------------------------------------------

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command compare_names $found
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

# The spine lies between the inner edges of the west and east slices, the
# channels between the two slices of each column.
proc spine_box {} {
  global slice_master
  set west {}
  set east {}
  foreach slice [instances_of $slice_master] {
    lappend west [microns [[$slice getBBox] xMax]]
    lappend east [microns [[$slice getBBox] xMin]]
  }
  lassign [box_microns [[ord::get_db_block] getCoreArea]] x0 y0 x1 y1
  list [tcl::mathfunc::min {*}$west] $y0 [tcl::mathfunc::max {*}$east] $y1
}

proc channel_boxes {} {
  global slice_master
  lassign [box_microns [[ord::get_db_block] getCoreArea]] x0 y0 x1 y1
  set lower {}
  set upper {}
  foreach slice [instances_of $slice_master] {
    lassign [box_microns [$slice getBBox]] sx0 sy0 sx1 sy1
    if {$sy0 < ($y0 + $y1) / 2.0} { lappend lower $sy1 } else { lappend upper $sy0 }
  }
  set bottom [tcl::mathfunc::max {*}$lower]
  set top    [tcl::mathfunc::min {*}$upper]
  lassign [spine_box] spine_x0 - spine_x1
  dict create west [list $x0 $bottom $spine_x0 $top] east [list $spine_x1 $bottom $x1 $top]
}

proc core_centre {} {
  lassign [box_microns [[ord::get_db_block] getCoreArea]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
