# func mode of the 133 MHz speed grade: its core clock setting, then the mode's shared constraints
source [file join [file dirname [info script]] core_clock_133.sdc]
source [file join [file dirname [info script]] modes func.sdc]
