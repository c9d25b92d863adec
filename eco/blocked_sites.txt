147.099 19.124 149.167 21.142
149.691 13.688 151.728 15.742
