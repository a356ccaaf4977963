# applies to: toy_stuck.stil
s/"clk" = /clk = /g
s/"resets" = /resets = /g
s/^  "tck" In;$/  tck In;/
