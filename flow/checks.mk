# Own checks of the targets that the sign-off command does not measure
