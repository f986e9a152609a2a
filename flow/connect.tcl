# New repair buffers join the supplies here, with the test-control buffers
# held as in every other stage.
ccc_global_connect
