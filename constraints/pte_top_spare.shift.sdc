# Release 1.3 base layers: the top's own constraints at 888 ps.
source [file join [file dirname [info script]] pte_top.shift.sdc]
