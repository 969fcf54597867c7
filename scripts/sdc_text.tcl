# ------------------------------------------------------------------------------
# sdc_text.tcl : constraint text with its sourced files in place
# ------------------------------------------------------------------------------

# A grade's constraints set a value and then source the common file from their
# own folder. The text of such a file is taken with each of those source lines
# replaced by the sourced file, less its banner, and sdc_files lists every file
# read.
proc sdc_text {path} {
  lappend ::sdc_files $path
  set handle [open $path]
  set text   [read $handle]
  close $handle
  set folder [file dirname $path]
  set out {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      set inner [sdc_text [file join $folder $name]]
      regsub {\A#\s*-+\n#[^\n]*\n#\s*-+\n} $inner {} inner
      lappend out $inner
      continue
    }
    lappend out $line
  }
  return [join $out \n]
}
