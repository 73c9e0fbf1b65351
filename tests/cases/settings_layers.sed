# Signal routing reaches M8
s/^set signal_layers M2-M[0-9]*/set signal_layers M2-M8/
