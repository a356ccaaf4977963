# applies to: toy_stuck.stil
# expect: Call load_unload leaves data of scan_out[0] unused
s/^        "scan_outputs" = ##;$/        "scan_outputs" = XX;/
