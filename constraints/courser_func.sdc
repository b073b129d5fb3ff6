# ------------------------------------------------------------------------------
# courser_func.sdc   Top level constraints, functional sign-off mode
# ------------------------------------------------------------------------------

# Functional mode holds both test controls low. The case analysis comes ahead
# of the port delays, which are measured on the clock tree that it leaves.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] courser.sdc]

# ==============================================================================
# Scan data
# ==============================================================================

# scan_en is held low, so every SI pin that scan_in reaches is deselected and
# its setup at 709.2 ps bears on nothing. The equivalence run proves each
# routed netlist, with scan_en at 0, equal to the RTL, in which scan_in drives
# nothing and scan_out is tied low. Their hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
