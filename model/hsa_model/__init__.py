# COUA-HSA reference model
