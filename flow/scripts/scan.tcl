# Scan flop swap

# Replace every flop by its scan twin and open the clock gates in shift.
# SDFH has only QN, which matches DFFHQN. A flop with Q gets an inverter
# behind its twin, so the net that Q drove keeps its value. Each SI is tied to
# its own QN, so a flop holds in shift until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the scan enable net
  set enable_term [$block findBTerm $enable_port]
  if { $enable_term == "NULL" } {
    utl::error FLW 701 "No port $enable_port for the scan enable."
  }
  set enable_net [$enable_term getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFH(QN?)x(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> output drive flavor] } {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if { $twin == "NULL" } {
      utl::error FLW 702 "No scan twin SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]."
    }

    # Create the twin beside the old flop
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {D CLK} {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net

    # Drive the old output net from QN, through an inverter for a Q flop
    set output_net [[$inst findITerm $output] getNet]
    if { $output eq "QN" } {
      if { $output_net == "NULL" } {
        set output_net [odb::dbNet_create $block "${name}__qn"]
      }
      [$scan findITerm QN] connect $output_net
    } else {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] "${name}__q"]
      set inner_net [odb::dbNet_create $block "${name}__qn"]
      [$scan findITerm QN] connect $inner_net
      [$inverter findITerm A] connect $inner_net
      if { $output_net != "NULL" } {
        [$inverter findITerm Y] connect $output_net
      }
      set output_net $inner_net
      incr inverted
    }
    [$scan findITerm SI] connect $output_net

    # Take the old flop's name
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  # Open the clock gates whose test pin synthesis tied low
  set opened 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if { $net == $enable_net } {
      continue
    }
    if { $net != "NULL" && ![tied_low $net] } {
      utl::warn FLW 703 "Clock gate [$inst getName] has its test pin on [$net getName]; left as it is."
      continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr opened
  }
  remove_unloaded_ties

  utl::info FLW 704 "Swapped $swapped flops for scan twins ($inverted with an inverter), opened $opened clock gates in shift."
}

# A net driven only by a tie-low cell
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

# Drop tie cells that drive nothing
proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
    }
  }
}
