# Release 1.1's claim rule: an input inside a packet is no claim candidate
s/\(assign candidate\[8\*o+i\] = head_valid\[8\*i+o\] & header\) & ~held\[o\]/\1 \& ~locked[i] \& ~held[o]/
