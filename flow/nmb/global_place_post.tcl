# After the top's global placement: the band channels' cells onto their
# channels, then the scan chains stitched by location
source [file join [file dirname [info script]] band_channels.tcl]
source [file join [file dirname [info script]] ../lib/place_stitch.tcl]
