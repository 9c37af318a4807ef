# ------------------------------------------------------------------------------
# scan_swap.tcl  Flops replaced by scan flops
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ==============================================================================
# Scan twins
# ==============================================================================

set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_twin(sg13g2_dfrbp_1)  sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2)  sg13g2_sdfrbp_2

# ==============================================================================
# Scan enable
# ==============================================================================

# The pad's core-side net carries scan_en into every scan flop. The clock
# gates take the same net through their test enable in the RTL.
set scan_en_net [[[$block findInst pad_scan_en] findITerm p2c] getNet]
if { $scan_en_net == "NULL" } {
  utl::error FLW 821 "pad_scan_en drives no net."
}

# ==============================================================================
# Swap
# ==============================================================================

# Each flop is rebuilt under its own name on the scan master, so register
# names stay those of synthesis. SCD is tied to the flop's own Q until the
# chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if { ![info exists scan_twin($old_master)] } {
    continue
  }
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      set pin_net([[$iterm getMTerm] getName]) $net
    }
  }
  odb::dbInst_destroy $inst

  set new_inst [odb::dbInst_create $block [$db findMaster $scan_twin($old_master)] $name]
  foreach pin [array names pin_net] {
    [$new_inst findITerm $pin] connect $pin_net($pin)
  }
  [$new_inst findITerm SCE] connect $scan_en_net
  if { ![info exists pin_net(Q)] } {
    set pin_net(Q) [odb::dbNet_create $block "${name}_scan_q"]
    [$new_inst findITerm Q] connect $pin_net(Q)
  }
  [$new_inst findITerm SCD] connect $pin_net(Q)
  array unset pin_net
  incr swapped
}

utl::info FLW 822 "Swapped $swapped flops for scan flops."

# ==============================================================================
# Bank clock gates
# ==============================================================================

# Synthesis ties the test enable of the gates it adds low. Each is moved to
# scan_en, so that scan shift runs with every gate open, and a tie cell left
# without loads goes.
set opened 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set old_net  [$test_pin getNet]
  if { $old_net == $scan_en_net } {
    continue
  }
  $test_pin connect $scan_en_net
  incr opened
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}

utl::info FLW 823 "Tied the test enable of $opened bank clock gates to scan_en."
