# laypnr: each group of placement_groups is kept together by global placement
foreach group $::placement_groups {
  placement_cluster [get_cells $group]
}
