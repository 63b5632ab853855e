create_blockage -region {1.08 1.08 4.32 1.62} -max_density 50
