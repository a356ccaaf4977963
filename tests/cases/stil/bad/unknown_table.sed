# applies to: toy_stuck.stil
# expect: waveform table scan is not one of shift, capture, ring_capture, reset, tap
s/WaveformTable "shift"/WaveformTable "scan"/
