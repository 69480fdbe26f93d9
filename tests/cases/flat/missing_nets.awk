/^\*D_NET/ {
    nets++
    skipping = nets <= 20
}
skipping {
    if (/^\*END/) {
        skipping = 0
    }
    next
}
{
    print
}
