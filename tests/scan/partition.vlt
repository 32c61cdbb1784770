`verilator_config

// The partition is built once for its four instances, since the flattened
// top takes several times longer to build.
hier_block -module "tcm_port"
