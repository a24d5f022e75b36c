# port buffers added by global placement join the supplies
global_connect
