# applies to: scan/final/cmap_part.chains
# expect: partition segment 0: declared 774 flip-flops, lists 773
/^flop g_read\[1\]\.read_word\[59\]\$_DFF_P_ /d
