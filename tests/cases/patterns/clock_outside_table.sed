# applies to: chain.cycles
# expect: clk pulses in table reset, which gives it no pulse
0,/^shift /s/^shift /reset /
