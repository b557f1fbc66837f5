# release 3.2: the wide-capture derivative's settings, on its own netlist
source flow/grade_l17.tcl
