set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set started [clock milliseconds]
file mkdir $views_dir

proc report_view {file detail} {
  puts [format "%s: %.1f kB, %s, %.1f s" [file tail $file] [expr {[file size $file] / 1024.0}] $detail \
    [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

read_db $::env(VIEWS_ODB)
source [file join [file dirname [info script]] views $view.tcl]
