# applies to: cmap_part.chains
# expect: after the shifted load
/^flop g_read\[1\]\.read_word\[59\]\$_DFF_P_ /{h;d}
/^flop g_read\[1\]\.read_word\[45\]\$_DFF_P_ /G
