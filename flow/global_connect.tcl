# Buffers and resized cells from this stage join the supply nets too.
global_connect
