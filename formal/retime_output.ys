# Equivalence flow, not a solver proof: the products and adder trees are the same on both sides and
# are merged by equiv_struct, which a k-induction of the whole miter did not finish in 900 s.
# equiv_induct steps every flop on every cycle, the gated delay line too, which is the same logic on
# both sides. The gain register and the saturated sample are paired with the old signals by name.
proc
setattr -mod -unset top
flatten
opt_clean
async2sync
equiv_make output_path_reference output_path equiv
cd equiv
equiv_add -try u_output.half_gain u_interpolator.sum_half_gain
equiv_add -try u_output.sample_i u_output.saturated_i
equiv_add -try u_output.sample_q u_output.saturated_q
cd ..
equiv_struct
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
