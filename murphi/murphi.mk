# murphi targets
