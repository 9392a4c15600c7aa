# Own sign-off checks
