# Partition clock work after the tree: receive capture branch, matched
# delays on the receive bits, then timing repair against the built tree
source [file join [file dirname [info script]] ../lib/floorplan.tcl]
source [file join [file dirname [info script]] ../lib/clock.tcl]

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)
estimate_parasitics -placement

# Capture branch
# The tree builder balances the 144 capture flops with the receive FIFO's
# write side, about 400 ps deep. The capture flops are moved to a branch of
# their own, four buffers straight from the test mux, so that the data bits
# need only short matched delays.
set block [ord::get_db_block]
set capture {}
dict for {port names} [registers_by_port rx_link*] {
  lappend capture {*}$names
}
set mux_net [clock_mux_net u_rx_clock_mux]
clock_branch $mux_net $capture rx_capture {} BUFx6f_ASAP7_75t_R 4
detailed_placement
estimate_parasitics -placement

# Launch branch
# tx_fclk is the launch flops' own clock inverted, but the tree builder
# leaves the clock inverter on the core_clk pin's net, ahead of the whole
# tree. The launch flops and the inverter go onto a branch of their own from
# that net, which is then delayed to the mean latency of the other core_clk
# registers, so that paths into the launch flops see the usual skew and the
# forwarded clock leaves with its data. The branch is built of inverters to
# keep the clock's duty cycle, which decides where the rising edge of tx_fclk
# falls, and tx_fclk then gets buffers ahead of its port buffer to centre the
# data on it.
set launch {}
dict for {port names} [registers_by_port tx_link*] {
  lappend launch {*}$names
}
set core_net [[$block findBTerm core_clk] getNet]
set inverter [$block findInst [lindex [clock_mux_cells u_tx_link/u_tx_clock] 0]]
set launch_names {}
foreach name $launch {
  dict set launch_names [string map {\\ {}} $name]/CLK 1
}
set others {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {![dict exists $launch_names [get_full_name $pin]]} {
    lappend others $pin
  }
}
set target [mean_latency $others]
set launch_pins {}
foreach name $launch {
  lappend launch_pins {*}[get_pins $name/CLK]
}
clock_branch $core_net $launch tx_launch INVx8_ASAP7_75t_L INVx6_ASAP7_75t_L 4
set inverter_input [$inverter findITerm A]
$inverter_input disconnect
$inverter_input connect [[[$block findInst tx_launch_leaf1] findITerm Y] getNet]
detailed_placement
estimate_parasitics -placement
delay_branch tx_launch_root $launch_pins $target 10 INVx4_ASAP7_75t_L

# Forwarded clock
# A tx_link bit takes about 100 ps at the slow corner from the launch flop's
# clock pin to its port (flop, inverter and port buffer), and tx_fclk's
# falling edge about 45 ps from the same leaf (clock inverter and port
# buffer). Each BUFx4 ahead of tx_fclk's port buffer adds about 24 ps at the
# slow corner and 10 ps at the fast one. With five, the data switched 78 to
# 93 ps ahead of the falling edge at the slow corner (flat lane-skew run on
# the first tree), so two are used, which leaves about 15 ps at either
# corner.
delay_port_clock tx_fclk 2 BUFx4_ASAP7_75t_L

# With two corners in one session, OpenSTA mixes them in a generated clock's
# latency (slow data against a fast strobe), so every tx_link bit shows a
# setup and a hold miss of over 100 ps here that a session with one corner
# does not. The flow's repairs leave the transmit outputs alone. Sign-off and
# the lane-skew script time them one corner at a time.
set_false_path -to [get_ports tx_link*]

# Matched delays
# Each receive bit gets buffers in front of its capture flop until its delay
# from the pin is within 8 ps of the clock's insertion at that flop. Buffers
# of the clock branch's own kind keep the two in step across corners. With
# 15 ps, 31 bits came out up to 2.3 ps beyond the 40 ps limit at the slow
# corner in the flat lane-skew run on the routed partition (run r11).
match_capture_delays rx_link rx_fclk BUFx2_ASAP7_75t_R 8
detailed_placement
estimate_parasitics -placement
report_capture_skew rx_link rx_fclk $::env(REPORTS_DIR)/4_capture_skew.rpt

# scan_en
# The SDC holds scan_en at 0, so the timer sees a constant and none of the
# flow's repairs sized the net: sign-off found 96 ns of slew at its 7,499
# scan-enable pins (run r11). With the case analysis lifted for the moment,
# repair_design builds the net's buffer tree (338 buffers in a trial on the
# tree database of run r11), and the case analysis is set again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# Scan ports
# The chains are stitched after the flow has buffered the ports, so ten scan
# ports met a flop with no buffer between (sign-off's electrical check, run
# r11). Each scan port that meets anything but a buffer gets a BUFx2 at its
# pin here.
#
# In shift, test_clk reaches the receive FIFO's flops through the receive
# clock mux and their own branch, 112 ps after the mean of the core_clk
# registers at the slow corner and 65 ps at the fast one (sign-off, run r11),
# while the scan inputs are budgeted from that mean with a minimum of 0. A
# chain that starts at such a flop missed shift hold by 120 ps (scan_in[5]
# and scan_in[6]). The flow times func only, where those paths cross from
# core_clk to rx_fclk and are not timed, so its hold repair never sees them.
# The flow's own session cannot show the shift lateness, since test_clk is
# no clock in func. Each scan input whose first flop is clocked by rx_fclk in
# func therefore gets two HB4xp67 behind its buffer: about 226 ps at the
# slow corner and 110 ps at the fast one (one takes 113 ps at the slow
# corner in the routed partition), against the 120 and 65 ps missing.
# Those inputs' func paths cross into rx_fclk and are not timed, and their
# shift setup has 4 ns to spare.
proc scan_port_cell {name master_name location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_port_location {bterm} {
  set box [$bterm getBBox]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

proc is_buffer {inst} {
  set master_name [[$inst getMaster] getName]
  return [expr {[string match BUF* $master_name] || [string match HB* $master_name]}]
}

set receive_registers {}
foreach register [all_registers -clock rx_fclk -cells] {
  dict set receive_registers [get_full_name $register] 1
}
set receive_delays 2
set scan_buffers 0
set scan_delays 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_in* $port] && ![string match scan_out* $port]} {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $port _ label
  set net [$bterm getNet]
  set location [scan_port_location $bterm]
  if {[string match scan_in* $port]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    # Delay cells where the chain starts on a receive-clock flop
    set delays 0
    foreach pin [sta::get_fanout -from [get_ports $port] -flat -endpoints_only] {
      if {[dict exists $receive_registers [get_full_name [$pin instance]]]} {
        set delays $receive_delays
      }
    }
    # Port, buffer, delay cells, loads
    set chain [list BUFx2_ASAP7_75t_R]
    for {set index 0} {$index < $delays} {incr index} {
      lappend chain HB4xp67_ASAP7_75t_R
    }
    set out_net [odb::dbNet_create $block "scan_port_${label}_net"]
    foreach load $loads {
      $load disconnect
      $load connect $out_net
    }
    set previous $net
    set index 0
    foreach master_name $chain {
      set inst [scan_port_cell "scan_port_${label}_$index" $master_name $location]
      [$inst findITerm A] connect $previous
      if {$index == [llength $chain] - 1} {
        set next $out_net
      } else {
        set next [odb::dbNet_create $block "scan_port_${label}_net$index"]
      }
      [$inst findITerm Y] connect $next
      set previous $next
      incr index
    }
    incr scan_buffers
    incr scan_delays $delays
    puts "clock: $port gets a buffer and $delays delay cells"
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [is_buffer $driver] && [llength [$net getITerms]] == 1} {
      continue
    }
    set inst [scan_port_cell "scan_port_${label}_0" BUFx2_ASAP7_75t_R $location]
    set port_net [odb::dbNet_create $block "scan_port_${label}_net"]
    [$inst findITerm A] connect $net
    $bterm disconnect
    $bterm connect $port_net
    [$inst findITerm Y] connect $port_net
    incr scan_buffers
  }
}
puts "clock: $scan_buffers scan port buffers, $scan_delays scan input delay cells"
detailed_placement
estimate_parasitics -placement

# Crossbar write-data outputs
# xbar_req_wdata left the partition 20.7 ps late at the slow corner after
# routing (sign-off, run r11): an LVT SDFHx1 (82 ps to QN), the inverter
# for the true output and the port buffer, against the 0.85 ns output
# budget. The flow keeps scan flops out of its own sizing, so each flop that
# drives a crossbar request output through at most two cells is swapped
# here for the SLVT flop of the same size and layout.
set slvt_flops 0
foreach bterm [$block getBTerms] {
  if {![string match xbar_req_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(SDFH[A-Za-z0-9]*)_ASAP7_75t_[LR]$} $master_name -> base]} {
      $driver swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      incr slvt_flops
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
puts "clock: $slvt_flops crossbar request output flops swapped to SLVT"
estimate_parasitics -placement

# Repair against the tree
# The SDC was read again above with the tree built, so the port budgets now
# count from the clock's mean arrival at the registers. Hold repair of the
# scan links takes more buffers than the default cap of a fifth of the
# instances allows.
repair_timing_helper -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
repair_input_hold 10 HB2xp67_ASAP7_75t_L
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
clock_latency_summary {core_clk rx_fclk fab_clk} $::env(REPORTS_DIR)/4_clock_latency.rpt
global_connect
