# Top settings that a routed top must miss: channels of at most 11.9 um and no
# signal above M6
source [file join [file dirname [info script]] .. .. flow lze_top setup.tcl]
set channel_um 11.9
set top_signal_level 6
