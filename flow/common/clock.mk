# Clock insertion delay common to the partitions
# Mean register latency from a partition's clock pin at SS, in ps. The lane's tree comes
# out near it, and the packer's is padded up to it.
export CLOCK_INSERTION_PS = 300
