# SCAN FLOPS
# ASAP7 has no scan flop with Q, so each DFFHQN becomes the SDFH of the same size and
# threshold, whose QN keeps the function. The scan inputs are stitched after global
# placement. No scan flop has an asynchronous reset, so any other flop stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc xc_drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend flops $inst
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    utl::error FLW 910 "[$inst getName] ($master) has no scan replacement"
  }
}

foreach inst $flops {
  regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
}

# Gates that synthesis inferred come with the test enable tied low; those that the
# RTL instantiates already have theirs.
set tied 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set driven 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driven 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set driven 1
    }
  }
  if {!$driven} {
    $test_enable disconnect
    xc_drop_tie $net
    $test_enable connect $scan_enable
    incr tied
  }
}
utl::info FLW 911 "scan: [llength $flops] flops replaced, $tied of [llength $gates] clock gates moved onto scan_en"
