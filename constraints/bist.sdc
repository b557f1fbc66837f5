# bist mode of releases 1.0 and 1.1: their core clock setting, then the mode's shared constraints
source [file join [file dirname [info script]] core_clock.sdc]
source [file join [file dirname [info script]] modes bist.sdc]
