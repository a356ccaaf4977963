# applies to: toy_stuck.stil
# expect: tck has no value in this vector
/"capture_clk" {/,/}/{/"tck" = 0;/d}
