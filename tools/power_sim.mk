# the bench's own runs on the final netlists, with the monitor of the busy part beside it
POWER_SIM = $(NETSIM_RUN) --top cmap_tb --top power_window

# activity of the design under the bench, as SAIF
POWER_ACTIVITY = --activity $(1) --activity-scope cmap_tb.dut

# A window from $(1) to $(2) ps cuts the run at its end, which the simulator reports as a
# failed run, so the status file $(3) must show that it stopped at the time-out.
POWER_WINDOW = --activity-from $(1) -timeout $(2) --status $(3) --status-ended
POWER_WINDOW_ENDED = grep -q '^timeout ' $(1)
