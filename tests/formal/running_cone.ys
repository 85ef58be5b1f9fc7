# The reset synchronizers, both level synchronizers and the registers of the block, cut at the
# registers' inputs from the core, with every net that leaves them as an output
hierarchy -top frn
proc
cd frn

# cut
rename swap_pending swap_pending_rest
rename role role_rest
rename block_idle block_idle_rest
rename up_error_event up_error_event_rest
rename child_error_event child_error_event_rest
rename saturate_event saturate_event_rest
rename inf_nan_event inf_nan_event_rest
rename post_count post_count_rest
rename merge_event merge_event_rest
add -input swap_pending 1
add -input role 1
add -input block_idle 1
add -input up_error_event 1
add -input child_error_event 3
add -input saturate_event 1
add -input inf_nan_event 1
add -input post_count 2
add -input merge_event 1
connect -port u_regs swap_pending swap_pending
connect -port u_regs role role
connect -port u_regs block_idle block_idle
connect -port u_regs up_error_event up_error_event
connect -port u_regs child_error_event child_error_event
connect -port u_regs saturate_event saturate_event
connect -port u_regs inf_nan_event inf_nan_event
connect -port u_regs post_count post_count
connect -port u_regs merge_event merge_event

# cone and the nets that leave it
select -set roots o:apb_prdata o:apb_pready o:apb_pslverr w:core_rst_n w:root w:child_enable w:swap_request w:spare w:child_mask
select -set cone @roots %ci*
select -set rest c:* @cone %d
select -set leaving @cone c:* %i %co1 w:* %i @rest %ci1 w:* %i %i
select -list @cone c:* %i
select -list @leaving

# The cone holds exactly these units and the reset glue of the top, the rest reads nothing of it
# but the roots, and no flag or link reset of the crossings leaves it.
select -assert-count 7 @cone c:u_* %i
select -assert-none @cone c:u_* %i c:u_regs c:u_core_reset c:u_apb_reset c:u_apb_running_sync c:u_core_reset_seen c:u_core_link_reset c:u_apb_link_reset %u %u %u %u %u %u %d
select -assert-min 4 @leaving
select -assert-none @leaving @roots %d
select -assert-none @leaving w:apb_running w:core_running w:core_link_rst_n w:apb_link_rst_n w:apb_rst_n w:core_reset_seen %u %u %u %u %u %i

# keep the cone alone
delete @rest
delete -output o:* @cone %d
delete -input i:* @cone %d
expose @leaving o:* %d
select -assert-count 20 i:*
cd ..
flatten

# Registers keep their names, so that the proofs can name them in every copy
setattr -set keep 1 t:$aldff t:$adff t:$dff %u %u %co1 w:* %i
opt_clean
