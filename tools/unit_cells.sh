#!/bin/bash
# Buffers, ties and macros are left out, and a module counts once for each of its instances.
awk '
/^=== design hierarchy ===/ { module = ""; next }
/^=== / { module = $2; sub(/\$[0-9]+$/, "", module); next }
module != "" && NF == 3 && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(BUF|TIE|HB)/ { cells[module] += $1 }
module == "zuera_rg" && NF == 3 && $2 == "-" { instances[$3] += $1 }
END {
    total = 0
    for (name in cells) {
        count = (name in instances) ? instances[name] : 1
        sub(/\$[0-9]+$/, "", name)
        printf "%-20s %8d\n", name, cells[name] * count
        total += cells[name] * count
    }
    printf "%-20s %8d\n", "total", total
}' "$1" | sort -k2 -n
