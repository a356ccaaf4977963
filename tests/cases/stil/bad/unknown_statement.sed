# applies to: toy_stuck.stil
# expect: unknown statement 'Stop'
/"setup": Macro "test_setup";/a \  Stop;
