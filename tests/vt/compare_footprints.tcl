# usage: [DAMAGE=1] openroad -no_init -exit tests/vt/compare_footprints.tcl
# DAMAGE=1 adds one shape to a pin of INVx1_ASAP7_75t_R, and the check must fail

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set db [ord::get_db]

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE)} {
  set master [$db findMaster INVx1_ASAP7_75t_R]
  set mpin [lindex [[$master findMTerm A] getMPins] 0]
  odb::dbBox_create $mpin [[ord::get_db_tech] findLayer M1] 0 0 18 18
  puts "footprints: damaged pin A of INVx1_ASAP7_75t_R"
}

# Size, site, pins with their shapes, and obstructions. The threshold
# implant layers differ by name alone, so they are compared as one layer.
proc footprint {master} {
  set shapes [list size [$master getWidth] [$master getHeight] [[$master getSite] getName] [$master getType]]
  foreach mterm [$master getMTerms] {
    set pin [list pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [concat $pin [shape $box]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [concat obs [shape $box]]
  }
  return [lsort $shapes]
}

proc shape {box} {
  if {[$box isVia]} {
    set layer [[$box getTechVia] getName]
  } else {
    set layer [regsub {^(SL|L|R)VT} [[$box getTechLayer] getName] VT]
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set families 0
set equal 0
set differ {}
set lone {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
    incr families
    set reference [footprint $master]
    set same 1
    foreach flavour {R SL} {
      set twin [$db findMaster ${base}_ASAP7_75t_$flavour]
      if {$twin eq "NULL"} {
        lappend lone ${base}_ASAP7_75t_$flavour
        set same 0
        continue
      }
      set other [footprint $twin]
      if {$other ne $reference} {
        set first [lindex [concat [lmap a $reference b $other {if {$a eq $b} continue; list $a $b}] {{}}] 0]
        lappend differ "[$twin getName] against [$master getName]: [lindex $first 0] | [lindex $first 1]"
        set same 0
      }
    }
    incr equal $same
  }
}

puts "footprints: $families families of LVT, RVT and SLVT cells, $equal equal in size, site, pin shapes and obstructions"
foreach line $differ {
  puts "footprints: differs $line"
}
foreach name $lone {
  puts "footprints: no $name"
}
if {$families == 0 || $equal != $families} {
  puts "footprints: FAIL"
  exit 1
}
puts "footprints: PASS"
