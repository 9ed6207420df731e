# sign-off of every level and the project's own checks
