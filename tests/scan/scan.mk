# Scan shift simulation through every chain of the final netlists
