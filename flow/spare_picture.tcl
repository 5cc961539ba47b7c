read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells without the wires, every spare island highlighted, and the spares that a change took, listed in USED,
# in a colour of their own
set used {}
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  set listing [open $::env(USED)]
  foreach line [split [read $listing] \n] {
    if {[string match #* $line] || $line eq "" || [string match gate\t* $line]} continue
    lappend used [lindex [split $line \t] 2]
  }
  close $listing
}

proc draw {} {
  global used
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 4
  foreach name $used {
    select -type Inst -name $name -highlight 0
  }
  save_image -width 1600 $::env(IMAGE)
}
gui::show draw false
