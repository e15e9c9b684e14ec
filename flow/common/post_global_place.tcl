# After global placement: scan stitch, then buffers at the SRAM inputs
source [file join [file dirname [info script]] .. dft stitch.tcl]
source [file join [file dirname [info script]] sram_input_buffers.tcl]
