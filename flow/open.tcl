# Session start for every OpenROAD stage: kit views, level settings and checks
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set build $::env(BUILD)
set corners [list {*}$::env(CORNERS)]

# Level hooks
# A hook is optional unless its stage says otherwise.
proc hook {name} {
  set file flow/$::env(LEVEL)/$name.tcl
  if {[file exists $file]} {
    puts "hook $file"
    uplevel #0 [list source $file]
  }
}

# Physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Timing views
# A level without a macro view of some corner (the typical one) reads the kit's alone there.
source $platform_dir/liberty_suppressions.tcl
foreach corner $corners {
  if {![dict exists $macro_liberty $corner]} {
    dict set macro_liberty $corner {}
  }
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [dict get $liberty $corner] [dict get $macro_liberty $corner]] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [concat [dict get $liberty $corners] [dict get $macro_liberty $corners]] {
    read_liberty $file
  }
}

# Constraints and wire parasitics
# Any warning while the SDC is read, such as a name that matches nothing, stops the stage.
proc read_constraints {} {
  global sdc_file platform_dir
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages line]} {
    utl::error FLW 1 "$sdc_file: $line"
  }
  source $platform_dir/setRC.tcl
}

# Timing setup
# Unconstrained endpoints, unclocked registers, loops and missing port delays stop the stage.
proc check_constraints {} {
  utl::teeStringBegin
  set clean [check_setup -verbose]
  set messages [utl::teeStringEnd]
  if {!$clean} {
    utl::error FLW 2 "check_setup is not clean:\n$messages"
  }
}

# Supplies
# Every supply pin of every cell must sit on a supply net, and each supply net must pass the grid
# check, which sees unreached placed cells and floating shapes.
proc check_supplies {report_prefix} {
  set block [ord::get_db_block]
  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    utl::error FLW 3 "[llength $floating] supply pins are unconnected, first [lindex $floating 0]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -error_file ${report_prefix}_[$net getName].rpt
    }
  }
}

# Cells by threshold flavour, taps and fill left out
proc report_flavours {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  dict for {flavour count} $counts {
    puts [format "flavour %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
}
