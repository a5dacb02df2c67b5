# Flat timing of the top with its eight partitions at the slow corner, in sta

proc fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

foreach name {WC_NLDM_LIB_FILES SRAM_LIB NMB_SDC FLAT_DIR TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set flat_dir $::env(FLAT_DIR)
foreach name {nmb.v nmb_port.v nmb_slow.spef nmb_port_slow.spef} {
  if {![file exists $flat_dir/$name]} {
    fail "missing $flat_dir/$name"
  }
}

# Design
# Only the standard cells and the SRAM are read as Liberty, so nmb_port links
# to its own netlist and not to its timing model.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_verilog $flat_dir/nmb_port.v
read_verilog $flat_dir/nmb.v
link_design nmb

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nmb_port" *] { get_full_name $cell }]]
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $partitions] != 8 || [llength $srams] != 16} {
  fail "expected 8 partitions and 16 SRAMs in the flat netlist, found [llength $partitions] and [llength $srams]"
}

read_sdc $::env(NMB_SDC)

# Parasitics
read_spef $flat_dir/nmb_slow.spef
foreach partition $partitions {
  read_spef -path $partition $flat_dir/nmb_port_slow.spef
}

# Path groups
# For each port: the grant loop from any partition's arbitration register
# through a bank arbiter back to this port's register enables, the AND-OR bus
# from this port's transfer register to the SRAM pins, and the response path
# from the SRAMs through the response selects to this port's registers.
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set requests [get_pins [lmap partition $partitions { string cat $partition /xbar_req_valid }]]

set groups {}
foreach partition $partitions {
  dict set groups "$partition grant_loop" [list -through $requests -through [get_pins $partition/xbar_req_grant]]
  dict set groups "$partition request_bus" [list \
    -through [get_pins "$partition/xbar_req_write $partition/xbar_req_row* $partition/xbar_req_hen* $partition/xbar_req_wdata*"] \
    -to $sram_inputs]
  dict set groups "$partition response" [list -from $srams -through [get_pins $partition/xbar_rsp_rdata*]]
}

set report [open $::env(TIMING_REPORT) w]
puts $report "Flat timing at the slow corner, placed netlists and parasitics estimated from placement"
puts $report ""
puts $report [format "%-10s %12s %12s %12s" partition grant_loop request_bus response]

set worst {}
set empty {}
foreach partition $partitions {
  set row [list $partition]
  foreach kind {grant_loop request_bus response} {
    set ends [find_timing_paths {*}[dict get $groups "$partition $kind"] -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend empty "$partition $kind"
      lappend row -
      continue
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    lappend row [format %.1f $slack]
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $partition]
    }
  }
  puts $report [format "%-10s %12s %12s %12s" {*}$row]
}
puts $report ""
puts $report "Slack in ps. Worst path of each group:"
close $report

dict for {kind value} $worst {
  set partition [lindex $value 1]
  report_checks {*}[dict get $groups "$partition $kind"] -path_delay max -format full_clock -digits 1 \
    -fields {slew cap fanout} >> $::env(TIMING_REPORT)
}

if {[llength $empty] > 0} {
  fail "no path in [join $empty {, }]"
}
puts "flat timing: [dict size $worst] groups over [llength $partitions] partitions, report in $::env(TIMING_REPORT)"
