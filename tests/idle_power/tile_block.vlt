`verilator_config

// The tile is compiled once and serves all four instances
hier_block -module "mce_tile"
