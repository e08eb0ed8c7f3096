# Partition after global placement

# Buffer the inputs that port buffering left out
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] unread_inputs.tcl]

# Report the carrier loop stages
source [file join [file dirname [info script]] loop_stages.tcl]
