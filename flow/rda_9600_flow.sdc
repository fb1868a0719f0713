source [file dirname [file normalize [info script]]]/../constraints/rda_9600/rda_tap.sdc

# the union of the modes, as the release's flow constraints take it
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
