source flow/settings.tcl
set stage_input $build_dir/2_floorplan.odb
source flow/setup.tcl
set db [ord::get_db]

# SCAN ENABLE
# The core's scan_en net is the one that the scan_en pad drives.
set scan_en_net NULL
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set p2c [[$iterm getInst] findITerm p2c]
  if {$p2c ne "NULL"} {
    set scan_en_net [$p2c getNet]
  }
}
if {$scan_en_net eq "NULL"} {
  error "the scan_en pad drives no net"
}

# FLOP SWAP
# Each flop is rebuilt as its scan twin under the same name, with SCE on scan_en.
# SCD is left open until the chains are stitched after the first placement.
array set twin $scan_map
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
puts "scan: $swapped flops swapped"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Every gate takes scan_en
# instead, so that shift clocks every flop, and ties left without a load go.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  incr gates
  set sce [$inst findITerm SCE]
  set tied [$sce getNet]
  if {$tied eq $scan_en_net} {
    continue
  }
  $sce disconnect
  $sce connect $scan_en_net
  incr moved
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[[$tie getMaster] getName] in [list $tie_low $tie_high]} {
      odb::dbNet_destroy $tied
      odb::dbInst_destroy $tie
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate && [[$inst findITerm SCE] getNet] ne $scan_en_net} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}
puts "scan: $gates clock gates, $moved moved onto scan_en"

global_connect

# OUTPUT
write_db $build_dir/3_scan.odb
