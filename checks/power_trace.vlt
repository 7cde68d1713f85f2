`verilator_config
public_flat -module "irc_node_tb" -var "*"
