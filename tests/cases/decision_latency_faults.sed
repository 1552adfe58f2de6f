s/decided\[found\] = cycle;/decided[found] = cycle + 1;/
