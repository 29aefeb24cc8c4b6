{
  "plusargs": [
    "+test=workload",
    "+test=frames",
    "+test=converge +budget",
    "+test=pivot",
    "+test=gate",
    "+test=ties",
    "+test=core_reset +budget",
    "+test=core_reset +fabric_phase_ns=14.571",
    "+test=fabric_reset +budget",
    "+test=fabric_reset +fabric_phase_ns=14.571",
    "+test=protocol +budget",
    "+test=limits +budget"
  ]
}
