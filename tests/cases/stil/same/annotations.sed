# applies to: toy_stuck.stil
/"setup": Macro "test_setup";/a \  Ann {* scan patterns\n  follow *}
/^Procedures {$/i // procedures
