# Partition timing configuration
