# Supply band over the upper bank row

# The nearest VDD bumps lie 25 um further from the upper bank row than the VSS bumps, so over
# that row every other VSS M9 strap, counted from a VSS bump column, carries VDD instead. Each
# such strap is cut at the last VSS M8 strap below the row, and its V8 arrays and pin shapes
# follow the new net. The bump columns keep their nets, so the bump points stay where they
# were. The change touches M9 and V8 only, which no signal uses, so it is made on the routed
# database at the finish stage, and a block property keeps it from being made twice.
proc add_upper_row_band {block} {
  global pdn_mesh_pitch
  if {[odb::dbBoolProperty_find $block upper_row_band] ne "NULL"} {
    puts "final: the upper bank row's VDD band is in place"
    return
  }
  set m8 [[ord::get_db_tech] findLayer M8]
  set m9 [[ord::get_db_tech] findLayer M9]

  # collect the mesh of each rail
  foreach net_name {VDD VSS} {
    set swire($net_name) [lindex [[$block findNet $net_name] getSWires] 0]
    set mesh($net_name,M8) {}
    set mesh($net_name,M9) {}
    set mesh($net_name,V8) {}
    foreach box [$swire($net_name) getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [string match via8_9* [[$box getBlockVia] getName]]} {
          lappend mesh($net_name,V8) $box
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend mesh($net_name,M8) $box
      } elseif {[$box getTechLayer] eq $m9} {
        lappend mesh($net_name,M9) $box
      }
    }
  }
  set v8_array [[lindex $mesh(VDD,V8) 0] getBlockVia]

  # find the band: from the VDD M8 strap below the upper bank row to the top of the mesh
  set row_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set row_bottom [expr {max($row_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set band_bottom 0
  foreach box $mesh(VDD,M8) {
    if {[$box yMin] < $row_bottom} {
      set band_bottom [expr {max($band_bottom, [$box yMin])}]
    }
  }
  set vss_top 0
  foreach box $mesh(VSS,M8) {
    if {[$box yMax] < $band_bottom} {
      set vss_top [expr {max($vss_top, [$box yMax])}]
    }
  }

  # Find the first VSS bump column as make bumps does: the first VSS strap a quarter of the
  # 50 um bump pitch east of the first VDD strap.
  set bump_pitch 50.0
  set first_vdd inf
  foreach box $mesh(VDD,M9) {
    set first_vdd [expr {min($first_vdd, ([$box xMin] + [$box xMax]) / 2)}]
  }
  set first_column inf
  foreach box $mesh(VSS,M9) {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x >= $first_vdd + [ord::microns_to_dbu [expr {$bump_pitch / 4}]]} {
      set first_column [expr {min($first_column, $x)}]
    }
  }

  # split the straps an odd number of mesh pitches from a bump column
  set band_columns {}
  foreach box $mesh(VSS,M9) {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {round(double($x - $first_column) / [ord::microns_to_dbu $pdn_mesh_pitch]) % 2 == 0} continue
    set crossings {}
    foreach strap $mesh(VDD,M8) {
      if {[$strap yMin] >= $band_bottom && [$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax]} {
        lappend crossings [expr {([$strap yMin] + [$strap yMax]) / 2}]
      }
    }
    if {$crossings eq {}} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire(VSS) $m9 $x0 $y0 $x1 $vss_top STRIPE
    odb::dbSBox_create $swire(VDD) $m9 $x0 $band_bottom $x1 $y1 STRIPE
    foreach y $crossings {
      odb::dbSBox_create $swire(VDD) $v8_array $x $y STRIPE
    }
    lappend band_columns $x0 $x1 $y1
  }

  # drop the VSS V8 arrays on the VDD pieces
  foreach via $mesh(VSS,V8) {
    set x [expr {([$via xMin] + [$via xMax]) / 2}]
    foreach {x0 x1 y1} $band_columns {
      if {$x > $x0 && $x < $x1 && [$via yMin] > $vss_top} {
        odb::dbSBox_destroy $via
        break
      }
    }
  }

  # cut the VSS pin shapes and give the VDD pin the new pieces
  set vss_pin [lindex [[lindex [[$block findNet VSS] getBTerms] 0] getBPins] 0]
  set vss_status [$vss_pin getPlacementStatus]
  set vss_shapes {}
  foreach box [$vss_pin getBoxes] {
    set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {x0 x1 y1} $band_columns {
      if {[$box getTechLayer] eq $m9 && [$box xMin] == $x0 && [$box xMax] == $x1} {
        lset shape 4 $vss_top
      }
    }
    lappend vss_shapes $shape
  }
  set vss_port [$vss_pin getBTerm]
  odb::dbBPin_destroy $vss_pin
  set vss_pin [odb::dbBPin_create $vss_port]
  foreach shape $vss_shapes {
    odb::dbBox_create $vss_pin {*}$shape
  }
  $vss_pin setPlacementStatus $vss_status
  set vdd_pin [lindex [[lindex [[$block findNet VDD] getBTerms] 0] getBPins] 0]
  foreach {x0 x1 y1} $band_columns {
    odb::dbBox_create $vdd_pin $m9 $x0 $band_bottom $x1 $y1
  }
  odb::dbBoolProperty_create $block upper_row_band 1
  puts "final: [expr {[llength $band_columns] / 3}] VSS M9 straps carry VDD above [ord::dbu_to_microns $band_bottom] um"
}
