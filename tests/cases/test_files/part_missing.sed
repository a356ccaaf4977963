# applies to: scan/final/cmap_part.chains
# expect: partition segment 0: declared 772 flip-flops, lists 771
/^flop in_cell\[3\]\$_DFF_P_ /d
