# Floorplan settings with the descriptor port on the wrong edge

source flow/settings.tcl

# Move the descriptor group to the east edge
set moved {}
foreach group $pin_groups {
  if {[lindex $group 0] eq {desc_*}} {
    set group [lreplace $group 1 1 east]
  }
  lappend moved $group
}
set pin_groups $moved
