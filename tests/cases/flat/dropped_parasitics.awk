# -----------------------------------------------------------------------------
# dropped_parasitics.awk : every tenth net of a SPEF left out
# -----------------------------------------------------------------------------
/^\*D_NET / {
  count++
  dropped = (count % 10 == 0)
}
!dropped {
  print
}
/^\*END/ {
  dropped = 0
}
