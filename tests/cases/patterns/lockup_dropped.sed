# applies to: cmap_part.chains
# expect: scan_lockup_0 changed from
/^lockup scan_lockup_0 /d
