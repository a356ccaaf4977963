# toy TAP set-up, written by hand for the STIL writer's test
# trst_n rst_n ring_rst_n scan_en tms tdi tdo state
0 1 1 0 1 0 X Test-Logic-Reset
1 1 1 0 1 0 L Test-Logic-Reset
1 1 1 0 0 0 H Run-Test/Idle
