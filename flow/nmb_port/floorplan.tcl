# Pins and regions of the port partition
source [file join [file dirname [info script]] ../lib/floorplan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set middle [expr {[um [$die xMax]] / 2}]

# M5 strap pairs of the power grid. pdngen centres the first strap of each
# pair at the offset from the core edge.
set straps {}
set pair_width [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
set first [expr {$core_x0 + $::env(STRAP_OFFSET) - $::env(STRAP_WIDTH) / 2}]
for {set x $first} {$x < $core_x1} {set x [expr {$x + $::env(STRAP_PITCH)}]} {
  lappend straps [list $x [expr {$x + $pair_width}]]
}

# Pins stay 2 um clear of the corners, where the top's channels meet.
set pins_x0 [expr {[um [$die xMin]] + 2.0}]
set pins_x1 [expr {[um [$die xMax]] - 2.0}]

# Outer edge (north), west to east: fabric requests, receive link, transmit
# link, fabric responses. Each forwarded clock sits in the middle of its
# 144 data pins to keep the lane skew symmetric.
set rx_link [port_names rx_link*]
set tx_link [port_names tx_link*]
set fabric_request [port_names {fabric_req_valid fabric_req_ready fabric_req_write fabric_req_addr* fabric_req_hen* fabric_req_wdata*}]
set receive [concat [lrange $rx_link 0 71] rx_fclk [lrange $rx_link 72 end]]
set transmit [concat [lrange $tx_link 0 71] tx_fclk [lrange $tx_link 72 end]]
set fabric_response [port_names {fabric_rsp_rdata* fabric_rsp_err fabric_rsp_write fabric_rsp_valid fabric_rsp_ready}]
place_pin_groups north M5 $pins_x0 $pins_x1 $straps [list $fabric_request $receive $transmit $fabric_response]

# Inner edge (south). The requests leave west of the middle and the responses
# enter east of it, below their own halves of the partition. core_clk is
# exactly at the middle, where the top's clock tree reaches it.
set configuration [port_names {cfg_ready cfg_wide cfg_win_lo* cfg_win_hi* stat_req_errors* stat_rx_errors*}]
set crossbar_request [port_names {xbar_req_valid xbar_req_bank* xbar_req_grant xbar_req_write xbar_req_tag* xbar_req_row* xbar_req_hen* xbar_req_wdata*}]
set test_west [port_names {scan_in* scan_en test_mode fab_rst_n fab_clk}]
set test_east [port_names {test_clk core_rst_n scan_out*}]
set crossbar_response [port_names {xbar_rsp_valid xbar_rsp_tag* xbar_rsp_rdata*}]

set core_clk_track [lindex [edge_tracks M5 south [expr {$middle - 0.001}] [expr {$middle + 0.001}] $straps] 0]
if {$core_clk_track eq "" || abs([um $core_clk_track] - $middle) > 0.0005} {
  error "no free M5 track at the middle of the inner edge ($middle um)"
}
place_edge_pin core_clk M5 south $core_clk_track 0.192
place_pin_groups south M5 $pins_x0 [expr {$middle - 4.5}] $straps [list $configuration $crossbar_request]
place_pin_groups south M5 [expr {$middle - 4.0}] [expr {$middle - 0.1}] $straps [list $test_west]
place_pin_groups south M5 [expr {$middle + 0.1}] [expr {$middle + 4.0}] $straps [list $test_east]
place_pin_groups south M5 [expr {$middle + 4.5}] $pins_x1 $straps [list $crossbar_response]

# Regions
# The capture and launch flops of the links sit in bands along the outer edge
# under their own pins, and the crossbar registers in bands along the inner
# edge. The bands are inclusive, so buffers and the matched delays of the
# receive bits can still be placed among the flops. The bands are sized at
# half density for the plain flops, which leaves about 40% free once the scan
# swap has widened them.
set density 0.5

# Each bit of a link must have a flop of its own. A bit that synthesis tied
# off has none and is reported.
foreach {bus kind} {rx_link capture tx_link launch} {
  set registers {}
  dict for {port names} [registers_by_port $bus*] {
    if {[llength $names] == 0} {
      puts "floorplan: $port has no $kind flop"
    } elseif {[llength $names] > 1 || [dict exists $registers [lindex $names 0]]} {
      error "$port shares its $kind flop with another bit or has several: $names"
    }
    foreach name $names {
      dict set registers $name $port
    }
  }
  set $kind [dict keys $registers]
}
foreach {name registers pins} [list rx_capture $capture $receive tx_launch $launch $transmit] {
  lassign [pin_span $pins] x0 x1
  set depth [band_depth $registers [expr {$x1 - $x0}] $density]
  create_region $name INCLUSIVE [list $x0 [expr {$core_y1 - $depth}] $x1 $core_y1] $registers
}

# The arbitration register holds valid and bank, and feeds the transfer
# register, which drives the rest of the request fields.
set transfer_fields {xbar_req_write xbar_req_row* xbar_req_hen* xbar_req_wdata* xbar_req_tag*}
set arbitration [launch_registers {xbar_req_valid xbar_req_bank*}]
set transfer [launch_registers $transfer_fields]
set request [lsort -unique [concat $arbitration $transfer [feeding_registers $transfer_fields]]]
set response [capture_registers {xbar_rsp_valid xbar_rsp_tag* xbar_rsp_rdata*}]
foreach {name registers pins} [list xbar_request $request $crossbar_request xbar_response $response $crossbar_response] {
  lassign [pin_span $pins] x0 x1
  set depth [band_depth $registers [expr {$x1 - $x0}] $density]
  create_region $name INCLUSIVE [list $x0 $core_y0 $x1 [expr {$core_y0 + $depth}]] $registers
}
