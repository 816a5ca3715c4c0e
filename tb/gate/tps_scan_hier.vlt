`verilator_config
// The bank is built once for its four copies.
hier_block -module "tps_bank"
hier_block -module "tps_seq"
