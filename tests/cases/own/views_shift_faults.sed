# ==============================================================================
# views_shift_faults.sed : shift model with wrong name, clock and holds
# ==============================================================================
s/^library (dbr_shift_slow) {$/library (dbr_slow) {/
/^    pin("scan_in\[3\]") {$/,/^    }$/ s/timing_type : hold_rising;/timing_type : setup_rising;/
/^    pin("scan_in\[5\]") {$/,/^    }$/ {
  /timing_type : hold_rising;/,/^      }$/ s/values("[-0-9.]*")/values("10.00000")/
}
/^    pin("scan_out\[9\]") {$/,/^    }$/ s/related_pin : "cfg_clk";/related_pin : "core_clk";/
