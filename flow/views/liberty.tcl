set block [ord::get_db_block]
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES
# Only this corner's Liberty is loaded. With several corners in one session
# every view would get the slow clock-to-output. The kit ships some files in
# two releases of equal content, so one file is read per cell group and Vt.
foreach lib [[ord::get_db] getLibs] {
  set lib_name [$lib getName]
  if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} $lib_name -> vt]} {
    set groups {}
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${kit_corner}_nldm_2*]] {
      regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $file] -> group
      if {![dict exists $groups $group]} {
        dict set groups $group $file
        read_liberty $file
      }
    }
    if {[dict size $groups] == 0} {
      error "no $kit_corner Liberty for $lib_name"
    }
  } elseif {[string match fakeram* $lib_name]} {
    read_liberty $platform_dir/lib/NLDM/$lib_name.lib
  }
}

# PARASITICS AND CONSTRAINTS
# The model describes functional operation as sign-off times it, with scan_en
# held low. set_driving_cell is skipped, because write_timing_model would add
# the driver's delay to every arc.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
set ::writing_timing_model 1
set ::env(SIGNOFF_MODE) 1
read_sdc $::env(VIEWS_SDC)

# MODEL
set cell_name [$block getName]
set library_name ${cell_name}_$corner
set liberty_file $views_dir/$library_name.lib
write_timing_model -library_name $library_name -cell_name $cell_name $liberty_file.tmp

# SUPPLY PINS
# The model lists VDD and VSS as plain inputs. They become pg_pin groups with
# a voltage map, as in the kit's Liberty, so that a netlist without supply
# connections leaves no input open.
set input [open $liberty_file.tmp]
set text [read $input]
close $input
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nom_voltage in the written model"
}
set voltage_map ""
foreach bterm [$block getBTerms] {
  set net_name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set pg_type primary_power; set level $voltage }
    GROUND { set pg_type primary_ground; set level 0 }
    default { continue }
  }
  set pattern "\n(\\s*)pin\\(\"$net_name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set replacement "\n\\1pg_pin ($net_name) {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$net_name\";\n\\1}"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "supply pin $net_name not found once in the written model"
  }
  append voltage_map "  voltage_map ($net_name, $level);\n"
}
regsub {(\n\s*nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$voltage_map" text
set output [open $liberty_file.tmp w]
puts -nonewline $output $text
close $output
file rename -force $liberty_file.tmp $liberty_file
report_view $liberty_file "$kit_corner corner"
