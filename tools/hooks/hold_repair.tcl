# laypnr's hold repair for the area derivative, sourced by the flow's repair_hold where HOLD_REPAIR_TCL
# names this file: ends that miss the margin are repaired and none that meets it is padded
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
