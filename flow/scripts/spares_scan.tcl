# Spare cells and scan chains after the first global placement

# Add the spare clusters first, so that their flip-flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
