s/\(assign candidate\[8\*o+i\] = head_valid\[8\*i+o\] & header\) & ~locked\[i\]/\1/
