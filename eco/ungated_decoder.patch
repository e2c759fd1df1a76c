Keep the scheduler, the configuration decoder and the pass-through stages out
of clock-gate inference, as the clock plan keeps them ungated.

--- a/flow/common/synth.tcl
+++ b/flow/common/synth.tcl
@@ -31,8 +31,12 @@
 # register banks with a shared enable
 # The gate's SE pin is tied low here and moved onto scan_enable by the scan swap
 # after floorplan, so that gated banks still shift.
+# The scheduler, the configuration decoder and the pass-through stages stay
+# on the ungated tree, so their banks keep plain enables.
 set clock_gate ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
-clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
+set ungated {ct_scheduler* ct_config* ct_ingest* ct_weight_pipe* ct_weight_stage* ct_clock_reset*}
+clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS) \
+  * {*}$ungated {*}[lrepeat [expr {[llength $ungated] - 1}] %u] %d
 tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$clock_gate
 
 # flip-flops and logic
