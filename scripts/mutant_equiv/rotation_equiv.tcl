# ----------------------------------------------------------------------
# rotation_equiv.tcl
# Transform against its rotation-product mutant, by induction
# ----------------------------------------------------------------------

# The mutant changes bit 22 of one compressor sum, which moves bits 22
# and up of the product and bit 23 of the carry word. The rotated sum
# takes bits 8 to 21 only. Those product bits are left unmatched, so the
# proof must carry every rotated sum across the two unmatched stages.
# Product p sits at bit 25p of the product word and at bit 27(2-p) of
# the save and carry words, and all three are left open at those bits.
set unmatched {}
foreach bit {22 49 76} {
  lappend unmatched "rotate_save\[$bit\]"
}
foreach bit {23 50 77} {
  lappend unmatched "rotate_carry\[$bit\]"
}
foreach bit {22 23 24 47 48 49 72 73 74} {
  lappend unmatched "rotate_product_all\[$bit\]"
}

set blacklist [open blacklist.txt w]
puts $blacklist [join $unmatched "\n"]
close $blacklist

proc prove_rotation {product bit} {
  yosys design -reset
  yosys read_slang --top acq_fft16 --ignore-assertions rtl/acq_pkg.sv rtl/acq_fft16.sv
  yosys rename acq_fft16 gold
  yosys design -stash gold
  yosys read_slang --top acq_fft16_mutant -G STUCK_PRODUCT=$product -G STUCK_BIT=$bit --ignore-assertions \
    rtl/acq_pkg.sv mutant/rtl/acq_fft16.sv
  yosys rename -top gate
  yosys design -stash gate
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate

  yosys proc
  yosys memory
  yosys opt_clean -purge

  # One wire per product bit, so that each can be matched or not
  foreach side {gold gate} {
    yosys cd $side
    yosys rename {rotate_product[0]} rotate_product_all
    yosys splitnets w:rotate_product_all w:rotate_save w:rotate_carry
    yosys cd ..
  }

  yosys equiv_make -blacklist blacklist.txt gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_struct
  yosys equiv_simple -seq 2
  yosys equiv_induct -seq 2
  yosys tee -q -o status.txt equiv_status
  set status [open status.txt]
  set text [read $status]
  close $status
  return [expr {![string match "*Equivalence successfully proven*" $text]}]
}

# Proofs, one for each of the three products
set failed 0
foreach product {0 1 2} {
  if {[prove_rotation $product 22]} {
    puts "ROTATION EQUIV FAIL: product $product, bit 22 not proved"
    set failed 1
  } else {
    puts "ROTATION EQUIV PASS: product $product, bit 22"
  }
}

# Control: bit 21 reaches the rotated sum, so it must stay unproved
if {[prove_rotation 0 21]} {
  puts "ROTATION EQUIV CONTROL CAUGHT: bit 21 not proved"
} else {
  puts "ROTATION EQUIV CONTROL MISSED: bit 21 proved"
  set failed 1
}

if {$failed} {
  error "rotation equivalence failed"
}
