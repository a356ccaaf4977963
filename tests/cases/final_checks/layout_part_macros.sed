# applies to: part-def
# expect: FAIL utilization
/^ *- [^ ]* RM_IHPSG13_1P_512x64_c2_bm_bist /d
