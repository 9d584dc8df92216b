# Scan flop swap

set stage_name scan
source flow/common.tcl
load_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each plain flop for its scan twin under the same name. odb cannot
# swap masters with different pins, so the flop is made anew and its
# clock, data and output nets are joined again. Scan enable and scan
# input are joined after global placement, when the chains and the enable
# tree can follow the cells' places.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* $name]} {
      set twin [$db findMaster [string map [list $plain $scan] $name]]
    }
  }
  if {$twin eq ""} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: swapped $swapped flops"

# put clock gates on scan_en
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    if {[$test_enable getNet] ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr rewired
  }
}
puts "scan: $gates clock gates, $rewired moved onto scan_en"

# connect supplies of new flops
global_connect

write_db $build_dir/scan.odb
puts "scan: wrote $build_dir/scan.odb"
