# Levice-IDU flow constraints

# Read the functional constraints with scan_en left free. Placement, the clock tree
# and routing then time the shift paths at the functional period as well and repair their hold,
# and the functional and shift modes of sign-off hold scan_en by case analysis.
set ::idu_scan_free 1
source [file join [file dirname [info script]] idu_func.sdc]
unset ::idu_scan_free
