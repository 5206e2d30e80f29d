# laypnr: repairs keep the port buffers that the flow places
set_opt_config -keep_port_buffers 1
