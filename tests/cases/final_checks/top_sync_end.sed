# applies to: top.chains
# expect: a synchronizer's first stage
s/^flop u_core_ctrl.status_sweep_count\[9\]\$_DFFE_PP0P_ /flop u_ring.u_need_sync.stage$_DFF_PP0_ /
