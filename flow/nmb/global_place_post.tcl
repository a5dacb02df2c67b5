# After the top's global placement: the band channels' cells onto their
# channels (NMB_BAND_CHANNELS: none, banks, or banks and crossbar), then the
# scan chains stitched by location
switch -- $::env(NMB_BAND_CHANNELS) {
  none {
    puts "band channels: none (NMB_BAND_CHANNELS)"
  }
  banks -
  {banks crossbar} {
    source [file join [file dirname [info script]] band_channels.tcl]
  }
  default {
    error "NMB_BAND_CHANNELS: none, banks or 'banks crossbar', not '$::env(NMB_BAND_CHANNELS)'"
  }
}
source [file join [file dirname [info script]] ../lib/place_stitch.tcl]
