"""Reference model of Eland-TC."""
