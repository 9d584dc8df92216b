# RTL files of one level

set top [lindex $argv 0]
set rtl_dir rtl

# Follow every module name that a needed file mentions, since each module
# has a file of its own name.
set needed {}
set pending [list $top]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$name in $needed} {
    continue
  }
  lappend needed $name
  set handle [open $rtl_dir/$name.sv]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  regsub -all {/\*.*?\*/} $text {} text
  foreach word [lsort -unique [regexp -all -inline {\m[A-Za-z_]\w*\M} $text]] {
    if {$word ni $needed && [file exists $rtl_dir/$word.sv]} {
      lappend pending $word
    }
  }
}

# print the package first
set files {}
foreach name $needed {
  if {[string match *_pkg $name]} {
    set files [linsert $files 0 $rtl_dir/$name.sv]
  } else {
    lappend files $rtl_dir/$name.sv
  }
}
puts [join $files " "]
