# the descriptor write register keeps its unknown start value through reset
s/^\( *\)full <= 1'b0;/\1full <= full;/
