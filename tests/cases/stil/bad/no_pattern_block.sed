# applies to: toy_stuck.stil
# expect: no Pattern block with a first pattern and its unload
s/^Pattern "stuck" {$/Patterns "stuck" {/
